/^  PIN VDD$/i\
  PIN ghost_in\
    DIRECTION INPUT ;\
    USE SIGNAL ;\
    PORT\
      LAYER Metal2 ;\
        RECT  1 0 1.2 0.72 ;\
    END\
  END ghost_in
