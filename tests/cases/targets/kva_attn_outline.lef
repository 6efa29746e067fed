# Outline of the routed partition, for the target check's own test of the top
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO kva_attn
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 197.478 BY 122.85 ;
END kva_attn
END LIBRARY
