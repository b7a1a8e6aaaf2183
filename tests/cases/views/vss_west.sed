/^  PIN VSS$/,/^  END VSS$/s/^\( *\)LAYER M9 ;$/&\n\1  RECT  0 20 2 22 ;/
