# -----------------------------------------------------------------------------
# miter.tcl
# Miter of the RTL against one mutated copy
# -----------------------------------------------------------------------------

# The RTL, the mutated copy and the output file come from formal.mk
set cells    tests/formal/cells.sv
set original [lsort [glob $::env(ORIGINAL_RTL)/*.sv]]
set mutated  [lsort [glob $::env(MUTANT_RTL)/*.sv]]

# ==============================================================================
# Both designs, flat, with the macros turned into ports
# ==============================================================================

# A macro's pins become outputs of the design and its read data an input, so
# the miter compares every pin and gives both designs the same read data.
proc flat_design {name files} {
  yosys read_slang --top price_index --ignore-assertions $::cells {*}$files
  yosys hierarchy -top price_index
  yosys proc
  yosys flatten
  yosys expose -evert t:fakeram*
  yosys rename price_index $name
}

flat_design original $original
yosys design -stash original

flat_design mutated $mutated
yosys design -copy-from original -as original original

# ==============================================================================
# Miter
# ==============================================================================

yosys miter -equiv -flatten -make_assert original mutated miter
yosys read_slang --top miter_top tests/formal/miter_top.sv
yosys hierarchy -top miter_top
yosys flatten

# With scan_mode held low the clock mux passes clk alone. The latch of each
# clock gate then becomes the enable of the registers behind it, so the proof
# runs on one clock with one step a cycle.
yosys opt -fast
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none t:\$dlatch

# x constants become 0 and every register starts at 0, in both
# designs alike; the open macro outputs become free inputs.
yosys setundef -zero -init
yosys setundef -undriven -anyseq
yosys opt_clean
yosys write_rtlil $::env(MITER)
