/^  PIN disp_out_ready$/,/^  END disp_out_ready$/s/RECT .*/RECT  1670.16 700.28 1670.88 700.48 ;/
