s/ || (reserved == 6'(DEPTH - 1) \&\& !push));/ || reserved == 6'(DEPTH - 1));/
