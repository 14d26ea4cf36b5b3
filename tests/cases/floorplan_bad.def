VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cutbank_asw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1779840 1194480 ) ;
ROW ROW_0 CoreSite 10080 245700 N DO 3667 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 249480 FS DO 3667 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 253260 N DO 3667 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_lb_ref.u_hi.u_ram.u_ram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 991800 ) N ;
    - u_lb_ref.u_lo.u_ram.u_ram RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 834720 991800 ) N ;
    - u_winner.u_ram.u_ram RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED ( 1367040 960120 ) N ;
    - u_lb_tgt.u_hi.u_ram.u_ram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - u_lb_tgt.u_lo.u_ram.u_ram RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 854880 11340 ) N ;
    - u_regs.ctrl_reg sg13g2_sdfrbpq_1 + PLACED ( 1500000 245700 ) N ;
    - u_regs.stat_reg sg13g2_sdfrbpq_1 + PLACED ( 1520000 245700 ) N ;
    - u_pix_in.row_reg sg13g2_sdfrbpq_1 + PLACED ( 300000 245700 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -105 0 ) ( 105 720 ) + FIXED ( 812160 360 ) N ;
    - aclk + NET aclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -105 0 ) ( 105 720 ) + FIXED ( 820320 360 ) N ;
    - pix_in_valid + NET pix_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -105 ) ( 360 105 ) + PLACED ( 1779480 600000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -105 0 ) ( 105 720 ) + PLACED ( 1400000 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -105 0 ) ( 105 720 ) + PLACED ( 1410000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -105 0 ) ( 105 720 ) + PLACED ( 1420000 360 ) N ;
END PINS
BLOCKAGES 5 ;
    - PLACEMENT + COMPONENT u_lb_ref.u_hi.u_ram.u_ram RECT ( 10080 951800 ) ( 834560 1183140 ) ;
    - PLACEMENT + COMPONENT u_lb_ref.u_lo.u_ram.u_ram RECT ( 794720 951800 ) ( 1111520 1183140 ) ;
    - PLACEMENT + COMPONENT u_winner.u_ram.u_ram RECT ( 1327040 920120 ) ( 1770240 1183140 ) ;
    - PLACEMENT + COMPONENT u_lb_tgt.u_hi.u_ram.u_ram RECT ( 10080 11340 ) ( 834560 242680 ) ;
    - PLACEMENT + COMPONENT u_lb_tgt.u_lo.u_ram.u_ram RECT ( 814880 11340 ) ( 1131680 242680 ) ;
END BLOCKAGES
NETS 6 ;
    - clk ( PIN clk ) ( u_pix_in.row_reg CLK ) ( u_regs.ctrl_reg CLK ) + USE SIGNAL ;
    - aclk ( PIN aclk ) ( u_regs.stat_reg CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_pix_in.row_reg SCD ) + USE SIGNAL ;
    - chain_0_1 ( u_pix_in.row_reg Q ) ( u_regs.ctrl_reg SCD ) + USE SIGNAL ;
    - chain_0_2 ( u_regs.ctrl_reg Q ) ( u_regs.stat_reg SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_regs.stat_reg Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
