/^  PIN smp_valid$/,/^  END smp_valid$/{/RECT/d}
