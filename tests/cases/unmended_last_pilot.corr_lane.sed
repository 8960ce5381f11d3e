# Last pilot sample from the raw count and spacing
s/16'(check_count - 4'd1) \* check_spacing/16'(pilot_count - 4'd1) * pilot_spacing/
