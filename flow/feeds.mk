# Feed points of the chip's TopMetal2 straps and the drop at each strap offset, included by the top Makefile

FEED_DEF      ?= $(BUILD)/final/$(DESIGN).def

# The block's place against the chip's straps is not known, so the sign-off takes the offset
# with the largest drop of a rail in make feed-offsets (150 um, VSS, on the release 1.2 layout).
FEED_OFFSET   ?= 150

FEED_OFFSETS  ?= 0 25 50 75 100 125 150 175
FEED_DIR      ?= build/feeds
FEED_JOBS     ?= 4
FEED_CORES    ?= 1
FEED_WINDOW   ?= stream

ifeq ($(FEED_WINDOW),stream)
  FEED_WINDOW_KEYS := [power]\nfrom_ns = "stream_start_ns"\nto_ns = "stream_end_ns"\n
else ifeq ($(FEED_WINDOW),whole)
  FEED_WINDOW_KEYS :=
else
  FEED_WINDOW_KEYS = $(error FEED_WINDOW must be stream or whole, not $(FEED_WINDOW))
endif

.PHONY: feed-points feed-offsets

# Committed sources of the sign-off
feed-points:
	python3 flow/feed_points.py --def $(FEED_DEF) --offset $(FEED_OFFSET) \
	  --out signoff/$(DESIGN).feeds.toml

# One configuration per offset, with its own fragment beside it
.PRECIOUS: $(FEED_DIR)/offset_%.toml

$(FEED_DIR)/offset_%.toml: FORCE
	mkdir -p $(FEED_DIR)
	python3 flow/feed_points.py --def $(FEED_DEF) --offset $* --out $(FEED_DIR)/feeds_$*.toml
	printf '# Sign-off of $(DESIGN) fed at the straps of offset $* um, window $(FEED_WINDOW)\n%s\n\n%b' \
	  'include = ["signoff/$(DESIGN).common.toml", "signoff/$(DESIGN).design.toml", "$(FEED_DIR)/feeds_$*.toml"]' \
	  '$(FEED_WINDOW_KEYS)' > $@

# A run's report is removed first, so a failed run can't leave old figures in the table.
feed-run-%: $(FEED_DIR)/offset_%.toml
	rm -rf $(FEED_DIR)/offset_$*
	signoff run $< --only power,ir --out $(FEED_DIR)/offset_$* -D build=$(BUILD) -j $(FEED_CORES) \
	  > $(FEED_DIR)/offset_$*.log 2>&1 || { tail -n 20 $(FEED_DIR)/offset_$*.log; exit 1; }
	tail -n 1 $(FEED_DIR)/offset_$*.log

feed-offsets:
	$(MAKE) --no-print-directory -k -j $(FEED_JOBS) $(addprefix feed-run-,$(FEED_OFFSETS)); \
	  runs=$$?; \
	  python3 flow/feed_table.py $(FEED_DIR) $(FEED_OFFSETS); table=$$?; \
	  [ $$runs -eq 0 ] && [ $$table -eq 0 ]

# The committed feed points must be those of the layout that make builds
.PHONY: feed-points-check
feed-points-check:
	mkdir -p $(FEED_DIR)
	python3 flow/feed_points.py --def $(FEED_DEF) --offset $(FEED_OFFSET) --out $(FEED_DIR)/check.toml
	diff <(grep -v '^#   python3' signoff/$(DESIGN).feeds.toml) <(grep -v '^#   python3' $(FEED_DIR)/check.toml) \
	  && echo "signoff/$(DESIGN).feeds.toml is that of $(FEED_DEF) at offset $(FEED_OFFSET) um"
