# Arrays to flip-flops, word by word under their RTL names
memory_collect
memory_map

# Registers that the RTL writes twice with the same next state (the arbiter's grant
# and its pin copy, the ingress's previous and decided queue, the mode flag in three
# units, the collars' copies of their memory's address and strobes) stay apart, so
# that each keeps its RTL name. Merged, the sign-off's rtl check found no partner for
# them and reported the registers and outputs behind them as different (runs 026 and
# 035). keep blocks only the merge: enables and resets are still folded into the
# flops, and the design is not flattened here, since a flatten and bit split ahead of
# synthesis gave deeper clock-gate enable logic in the receive queue (run 040). Bits
# that nothing reads across a module edge stay as flops (22 more than with the
# flatten, run 040).
setattr -set keep 1 t:\$*dff*
