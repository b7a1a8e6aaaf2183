/^  PIN res_valid$/,/^  END res_valid$/s/LAYER M5 ;/LAYER M6 ;/
