# tie on the enable of the winner's stage 24 clock gate
/\\u_winner\.u_cg_24\.u_cg /,/;/s/\.GATE([^)]*)/.GATE(1'b1)/
