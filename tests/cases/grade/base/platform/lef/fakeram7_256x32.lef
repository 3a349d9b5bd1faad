VERSION 5.7 ;
MACRO fakeram7_256x32
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
END fakeram7_256x32
END LIBRARY
