# Bad case of the cell census and the pad list: a cloned gate whose name no class of the census
# knows, and a clock pad without its bond pad.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outwash_blm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 600000 ) ;
COMPONENTS 6 ;
    - u_pad_n15_clk.u_cell sg13g2_IOPadIn + FIXED ( 400000 420000 ) S ;
    - u_pad_n14_vss.u_cell sg13g2_IOPadVss + FIXED ( 300000 420000 ) S ;
    - IO_BOND_u_pad_n14_vss.u_cell bondpad_70x70 + FIXED ( 305000 530000 ) N ;
    - u_core.u_permit.permit_a_q$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 200000 200000 ) N ;
    - _101_ sg13g2_nand2_1 + PLACED ( 220000 200000 ) N ;
    - clone7 sg13g2_nand2_1 + PLACED ( 240000 200000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 440000 565000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 340000 565000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS ( PIN VSS ) ( IO_BOND_u_pad_n14_vss.u_cell pad ) + USE GROUND ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( u_pad_n15_clk.u_cell pad ) + USE CLOCK ;
    - clk_core ( u_pad_n15_clk.u_cell p2c ) ( u_core.u_permit.permit_a_q$_DFF_P_ CLK ) + USE CLOCK ;
    - next ( _101_ Y ) ( clone7 A ) ( u_core.u_permit.permit_a_q$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
