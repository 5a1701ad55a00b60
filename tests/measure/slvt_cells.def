VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ids_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 8 ;
    - mret_valid_in SDFHx1_ASAP7_75t_R ;
    - _000001_ BUFx2_ASAP7_75t_SL ;
    - _000002_ INVx1_ASAP7_75t_SL ;
    - _000003_ INVx1_ASAP7_75t_L ;
    - FILLER_1_1 FILLERxp5_ASAP7_75t_R ;
    - FILLER_1_2 FILLERxp5_ASAP7_75t_R ;
    - FILLER_1_3 FILLERxp5_ASAP7_75t_R ;
    - TAP_TAPCELL_ROW_1 TAPCELL_ASAP7_75t_R ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
    - mret_valid + NET mret_valid + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( mret_valid_in CLK ) + USE CLOCK ;
    - mret_valid ( PIN mret_valid ) ( _000001_ A ) + USE SIGNAL ;
    - net1 ( _000001_ Y ) ( _000002_ A ) + USE SIGNAL ;
    - net2 ( _000002_ Y ) ( _000003_ A ) ( mret_valid_in D ) + USE SIGNAL ;
END NETS
END DESIGN
