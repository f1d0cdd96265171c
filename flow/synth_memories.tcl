# unpacked arrays as flip-flops, one word each
memory_collect
memory_map
