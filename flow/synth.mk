# Synthesis settings

# The stock adder map (FAx1, HAxp5) is slow at 1 GHz. Without it and with the fine-grained
# ABC pass skipped, ABC maps the adders for delay over three threshold flavors. LVT comes
# first, so flops, ties and clock buffers are LVT. State machines keep the RTL's encoding: a
# recoded one (run 7 made u_ldpc.data_tones one-hot) keeps its register names with another
# meaning, which sign-off's comparison with the RTL reads as a difference. For the same reason a
# register after a constant table stays a register (-nordff) and is not taken into the table's
# read port, where it came out under the table's name (u_mapper.ru_rom.seg1_hi).
# Multipliers are Booth-encoded (-booth). The deepest paths are the butterfly's 17 x 7 products,
# the rotator's and the mapper's, and with the stock array they had 22 to 49 ps at synthesis
# without wires (run 11), which placement and the tree's OCV used up.
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS     = -noabc -nofsm -nordff -booth

# DFFHQx4 has no scan twin. The Makefile adds it to DONT_USE_CELLS on make's command line,
# because the platform overwrites the variable, so every flop maps to DFFHQN.
export ULS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The largest memory is the LDPC code table (256 x 105 bits), a constant that maps to logic.
# The rest are small FIFOs and tables of flops. No SRAM-sized array is inferred.
export SYNTH_MEMORY_MAX_BITS = 32768

# Register arrays are mapped to flops word by word and every register is kept
# (flow/synth_registers.tcl).
export SYNTH_CANONICALIZE_TCL = flow/synth_registers.tcl

# Synthesis keeps the RTL's behaviour on undefined start states (-keepdc), so that registers
# which only a free start value makes constant or equal to a neighbour stay registers
# (flow/synth_keepdc.tcl, which runs the flow's synthesis script).
export SYNTH_SCRIPT = flow/synth_keepdc.tcl
