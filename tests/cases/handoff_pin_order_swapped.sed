# Pin order with m2s_flit[0] and m2s_flit[1] swapped along the south edge
/^south .* m2s_flit\[0\]$/{h;d}
/^south .* m2s_flit\[1\]$/G
