# The shift mode holds scan_en low, so no flop takes its scan input.
/^mode shift / { $4 = 0 }

{ print }
