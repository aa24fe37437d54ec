# ----------------------------------------------------------------------------
# outline_slice.lef
# Slice outline for the channel case
# ----------------------------------------------------------------------------
VERSION 5.8 ;
MACRO cmb_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 124.146 BY 62.91 ;
END cmb_slice
END LIBRARY
