# Partition outlines for the channel check's bad input
VERSION 5.8 ;
MACRO noc_router
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 30 BY 36 ;
END noc_router
MACRO noc_mem
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 36 ;
END noc_mem
END LIBRARY
