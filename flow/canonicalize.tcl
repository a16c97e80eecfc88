# Arrays to flip-flops, word by word under their RTL names
memory_collect
memory_map

# Register bits that nothing reads go first, since keep below would hold them
flatten
opt_clean
set flops -1
while { [set count [llength [tee -q -s result.string select -list t:\$*dff*]]] != $flops } {
  set flops $count
  splitcells t:\$*dff*
  opt_clean
}

# Registers that the RTL writes twice with the same next state (the arbiter's grant
# and its pin copy, the ingress's previous and decided queue, the mode flag in three
# units) stay apart, so that each keeps its RTL name. Merged, the sign-off's rtl check
# found no partner for them and reported the registers and outputs behind them as
# different (runs 026 and 035).
setattr -set keep 1 t:\$*dff*
