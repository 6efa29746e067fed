# Outline of the partition alone, for the floorplan check's own test of the top
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO kva_attn
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 188.000 BY 103.000 ;
END kva_attn
END LIBRARY
