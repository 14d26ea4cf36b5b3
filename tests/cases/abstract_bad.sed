/^  PIN pix_in_valid$/,/^  END pix_in_valid$/s/RECT .*/RECT  100 100 100.72 100.2 ;/
/^  OBS$/a\
    LAYER TopMetal2 ;\
      RECT  0 0 10 10 ;
