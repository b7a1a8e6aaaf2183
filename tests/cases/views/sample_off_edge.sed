/^  PIN smp_valid$/,/^  END smp_valid$/s/RECT .*;/RECT  0.5 93.456 0.6 93.48 ;/
