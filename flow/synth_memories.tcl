# ==============================================================================
# synth_memories.tcl  Register arrays mapped to word-wide flip-flops
# ==============================================================================

# Sourced by the flow after the sources are read (SYNTH_CANONICALIZE_TCL).
# The frontend infers a memory for every unpacked array. The synthesis script
# later merges the parallel ports of such a memory into wide ones, and the
# flip-flops are then named after the merged words: four entries of
# u_snr_estimator.threshold (40 bits each) became one word threshold[1] of 160
# bits, whose bit 0 is the RTL's threshold[4][0]. Names that stand for another
# RTL register than the one that they spell mislead a register-by-register
# comparison with the RTL. The arrays are mapped here, one flip-flop word for
# each array entry, before any port is merged, so that every flip-flop keeps
# its RTL name (threshold[4][0]).
memory -nowiden
opt_clean
