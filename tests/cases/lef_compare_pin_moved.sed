# Move one pin shape of the small abstract by 0.48 um along its edge
/^  PIN data_out\[0\]$/,/^  END data_out\[0\]$/s/RECT 0 10.2 0.5 10.48 ;/RECT 0 10.68 0.5 10.96 ;/
