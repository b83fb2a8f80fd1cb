# Top at the old 1.07:1 outline, with its partitions and memories and no cells

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN columbine_hb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 308286 288900 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 5709 BY 1 STEP 54 0 ;
ROW ROW_1069 asap7sc7p5t 0 288630 FS DO 5709 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_part0 hb_partition + FIXED ( 0 0 ) N ;
    - u_part1 hb_partition + FIXED ( 156162 0 ) FN ;
    - u_part2 hb_partition + FIXED ( 0 188460 ) FS ;
    - u_part3 hb_partition + FIXED ( 156162 188460 ) S ;
    - u_attr.u_attr0.u_ram fakeram7_64x256 + FIXED ( 39768 121056 ) FN ;
    - u_attr.u_attr1.u_ram fakeram7_64x256 + FIXED ( 79118 121056 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 144450 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) + USE SIGNAL ;
END NETS
END DESIGN
