VERSION 5.8 ;
MACRO voq_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 83.052 BY 114.210 ;
END voq_port
END LIBRARY
