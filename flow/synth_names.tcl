# ==============================================================================
# synth_names.tcl  Flip-flops that keep the RTL's names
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

# State registers keep the RTL's encoding. The synthesis script recodes a
# state machine that it finds (u_ring_node.state_q, two bits) to one-hot
# flip-flops named state_q[0] to [3], whose first two names spell the RTL's
# binary bits. Marked with the encoding "none", it is left as written.
opt_expr
opt_clean
opt -nodffe -nosdff
fsm_detect
setattr -set fsm_encoding {"none"} a:fsm_encoding
