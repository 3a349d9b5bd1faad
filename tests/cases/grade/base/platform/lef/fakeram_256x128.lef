VERSION 5.7 ;
MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
END fakeram_256x128
END LIBRARY
