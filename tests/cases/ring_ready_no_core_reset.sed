s/^    if (ring_reset || !core_reset_seen_n) begin$/    if (ring_reset) begin/
