VERSION 5.7 ;
MACRO fakeram7_64x256
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
END fakeram7_64x256
END LIBRARY
