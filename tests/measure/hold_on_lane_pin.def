VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ids_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - mret_valid_in SDFHx1_ASAP7_75t_R ;
    - chain_next SDFHx1_ASAP7_75t_R ;
    - hold1 BUFx2_ASAP7_75t_R ;
    - hold2 BUFx2_ASAP7_75t_R ;
    - _000001_ INVx1_ASAP7_75t_R ;
    - FILLER_1_1 FILLERxp5_ASAP7_75t_R ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
    - mret_valid + NET mret_valid + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( mret_valid_in CLK ) ( chain_next CLK ) + USE CLOCK ;
    - mret_valid ( PIN mret_valid ) ( hold1 A ) + USE SIGNAL ;
    - net1 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - net2 ( hold2 Y ) ( mret_valid_in D ) + USE SIGNAL ;
    - net3 ( mret_valid_in QN ) ( chain_next SI ) ( _000001_ A ) + USE SIGNAL ;
END NETS
END DESIGN
