# Top of the corrected outline around partitions of the old shape, which leave a 33 um channel

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN columbine_hb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 337554 270000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 6251 BY 1 STEP 54 0 ;
ROW ROW_999 asap7sc7p5t 0 269730 FS DO 6251 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_part0 hb_partition + FIXED ( 0 0 ) N ;
    - u_part1 hb_partition + FIXED ( 185436 0 ) FN ;
    - u_part2 hb_partition + FIXED ( 0 169560 ) FS ;
    - u_part3 hb_partition + FIXED ( 185436 169560 ) S ;
    - u_attr.u_attr0.u_ram fakeram7_64x256 + FIXED ( 39768 111600 ) FN ;
    - u_attr.u_attr1.u_ram fakeram7_64x256 + FIXED ( 79118 111600 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 135000 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) + USE SIGNAL ;
END NETS
END DESIGN
