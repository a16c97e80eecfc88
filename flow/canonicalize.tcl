# Arrays to flip-flops, word by word under their RTL names
memory_collect
memory_map
