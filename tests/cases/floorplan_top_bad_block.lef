# Partition of the old outline for the top floorplan case

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hb_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 152.118 BY 100.44 ;
END hb_partition

END LIBRARY
