# Output buffer whose sc_data register misses its reset
/if (!running) begin/{n;n;/sc_data <= 64'd0;/d}
