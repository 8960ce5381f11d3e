# Pilot symbol from the look-ahead register at a context load
s/^  assign pilot_symbol = ctx_load ? pilot_pattern\[1:0\] : pilot;$/  assign pilot_symbol = pilot;/
