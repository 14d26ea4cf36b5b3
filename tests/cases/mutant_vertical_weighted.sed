# sign-off's surviving mutant 18 of run r43: the vertical pass's target weight test stuck at 1
320s/ \&\& in_tgt_weight\[4\*(3\*g+t) +: 4\] != 4'd0;/;/
