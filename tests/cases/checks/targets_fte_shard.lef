VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fte_shard
  CLASS BLOCK ;
  SIZE 92 BY 184 ;
END fte_shard

END LIBRARY
