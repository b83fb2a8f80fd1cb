# Hardened block of the top chain case

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO chains_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.0 BY 10.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
  END clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END scan_out[0]
END chains_block

END LIBRARY
