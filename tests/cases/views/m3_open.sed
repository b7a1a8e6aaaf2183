/^  OBS$/,/^  END$/{/^ *LAYER M3 ;$/,/RECT/d}
