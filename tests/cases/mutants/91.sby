# Mutant 91 against the unmutated symbol_stage, with the finisher spacing that the testbench asserts

# proof must pass, free (without the spacing) must fail, reach must show a session end
[tasks]
proof
free
reach

[options]
proof: mode prove
free: mode bmc
reach: mode cover
depth 20
timeout 1800

[engines]
smtbmc z3

# Every register of both copies is an output of the miter, so the induction compares whole
# states. The unreset registers of both start at zero.
[script]
proof: read_slang --top symbol_stage -G NUM_LANES=40 symbol_stage.v magnitude.v seq_divider.v clk_gate.v 91_gate_cell.sv 91_finisher.sv
reach: read_slang --top symbol_stage -G NUM_LANES=40 symbol_stage.v magnitude.v seq_divider.v clk_gate.v 91_gate_cell.sv 91_finisher.sv
free: read_slang -D WITHOUT_SPACING --top symbol_stage -G NUM_LANES=40 symbol_stage.v magnitude.v seq_divider.v clk_gate.v 91_gate_cell.sv 91_finisher.sv
proc
rename symbol_stage original
read_slang --top symbol_stage_mutant -G NUM_LANES=40 symbol_stage_mutant.v magnitude.v seq_divider.v clk_gate.v 91_gate_cell.sv
proc
rename symbol_stage_mutant mutant
memory -nomap
memory_map
opt_clean
expose -shared -dff original mutant
miter -equiv -flatten -make_assert original mutant miter
hierarchy -top miter
formalff -declockgate
opt_clean
setundef -zero -init

[files]
symbol_stage.v
symbol_stage_mutant.v
magnitude.v
seq_divider.v
clk_gate.v
91_gate_cell.sv
91_finisher.sv
