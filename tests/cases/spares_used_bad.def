# Bad case of the spare-distance check: two whole spare groups 380 um apart, tied as the flow ties
# them, and an ECO that takes the NAND2 of spare_0_0. That leaves u_core.near_inverter about 400 um
# from the only group still whole.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outwash_blm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 480000 60000 ) ;
ROW ROW_0 CoreSite 20000 20000 N DO 900 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20000 23780 FS DO 900 BY 1 STEP 480 0 ;
COMPONENTS 25 ;
    - spare_0_0_flop sg13g2_dfrbp_1 + PLACED ( 20000 20000 ) N ;
    - spare_0_0_nand sg13g2_nand2_1 + PLACED ( 33920 20000 ) N ;
    - spare_0_0_nor sg13g2_nor2_1 + PLACED ( 35840 20000 ) N ;
    - spare_0_0_mux sg13g2_mux2_1 + PLACED ( 37760 20000 ) N ;
    - spare_0_0_inv_0 sg13g2_inv_1 + PLACED ( 42560 20000 ) N ;
    - spare_0_0_inv_1 sg13g2_inv_2 + PLACED ( 44000 20000 ) N ;
    - spare_0_0_buf_0 sg13g2_buf_1 + PLACED ( 45920 20000 ) N ;
    - spare_0_0_buf_1 sg13g2_buf_2 + PLACED ( 47840 20000 ) N ;
    - spare_0_0_tie_high sg13g2_tiehi + PLACED ( 30080 23780 ) FS ;
    - spare_0_0_tie_low_0 sg13g2_tielo + PLACED ( 32000 23780 ) FS ;
    - spare_0_0_tie_low_1 sg13g2_tielo + PLACED ( 33920 23780 ) FS ;
    - spare_0_1_flop sg13g2_dfrbp_1 + PLACED ( 400160 20000 ) N ;
    - spare_0_1_nand sg13g2_nand2_1 + PLACED ( 414080 20000 ) N ;
    - spare_0_1_nor sg13g2_nor2_1 + PLACED ( 416000 20000 ) N ;
    - spare_0_1_mux sg13g2_mux2_1 + PLACED ( 417920 20000 ) N ;
    - spare_0_1_inv_0 sg13g2_inv_1 + PLACED ( 422720 20000 ) N ;
    - spare_0_1_inv_1 sg13g2_inv_2 + PLACED ( 424160 20000 ) N ;
    - spare_0_1_buf_0 sg13g2_buf_1 + PLACED ( 426080 20000 ) N ;
    - spare_0_1_buf_1 sg13g2_buf_2 + PLACED ( 428000 20000 ) N ;
    - spare_0_1_tie_high sg13g2_tiehi + PLACED ( 410240 23780 ) FS ;
    - spare_0_1_tie_low_0 sg13g2_tielo + PLACED ( 412160 23780 ) FS ;
    - spare_0_1_tie_low_1 sg13g2_tielo + PLACED ( 414080 23780 ) FS ;
    - u_core.near_inverter sg13g2_inv_1 + PLACED ( 20000 23780 ) FS ;
    - u_core.clock_buffer sg13g2_buf_2 + PLACED ( 420320 23780 ) FS ;
    - u_core.load_buffer sg13g2_buf_1 + PLACED ( 424160 23780 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 420000 0 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( u_core.clock_buffer A ) + USE CLOCK ;
    - clock_leaf ( u_core.clock_buffer X ) ( spare_0_0_flop CLK ) ( spare_0_1_flop CLK ) + USE CLOCK ;
    - spare_0_0_high ( spare_0_0_tie_high L_HI ) ( spare_0_0_flop RESET_B ) + USE SIGNAL ;
    - spare_0_0_low_0 ( spare_0_0_tie_low_0 L_LO ) ( spare_0_0_flop D ) ( spare_0_0_nand B )
      ( spare_0_0_nor A ) ( spare_0_0_nor B ) ( spare_0_0_mux A0 ) + USE SIGNAL ;
    - spare_0_0_low_1 ( spare_0_0_tie_low_1 L_LO ) ( spare_0_0_mux A1 ) ( spare_0_0_mux S )
      ( spare_0_0_inv_0 A ) ( spare_0_0_inv_1 A ) ( spare_0_0_buf_0 A ) ( spare_0_0_buf_1 A ) + USE SIGNAL ;
    - spare_0_1_high ( spare_0_1_tie_high L_HI ) ( spare_0_1_flop RESET_B ) + USE SIGNAL ;
    - spare_0_1_low_0 ( spare_0_1_tie_low_0 L_LO ) ( spare_0_1_flop D ) ( spare_0_1_nand A ) ( spare_0_1_nand B )
      ( spare_0_1_nor A ) ( spare_0_1_nor B ) ( spare_0_1_mux A0 ) + USE SIGNAL ;
    - spare_0_1_low_1 ( spare_0_1_tie_low_1 L_LO ) ( spare_0_1_mux A1 ) ( spare_0_1_mux S )
      ( spare_0_1_inv_0 A ) ( spare_0_1_inv_1 A ) ( spare_0_1_buf_0 A ) ( spare_0_1_buf_1 A ) + USE SIGNAL ;
    - eco_fix_in ( u_core.near_inverter Y ) ( spare_0_0_nand A ) + USE SIGNAL ;
    - eco_fix ( spare_0_0_nand Y ) ( u_core.load_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
