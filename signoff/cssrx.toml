# Sign-off configuration of cssrx, the one level of Curlew-CSSRX
include = "signoff/cssrx.common.toml"

# The kit's extra DRC rules run for over an hour at this size; they are left
# out as at a release and run by signoff/cssrx_fulldrc.toml
[decks]
extra_rules = false
