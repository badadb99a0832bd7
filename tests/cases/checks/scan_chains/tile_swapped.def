# Copy of road_tile_scan.def with flop_d[0] and flop_d[1] swapped in chain_3
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN road_tile ;

SCANCHAINS 4 ;
  - chain_0
    + PARTITION chain_0
    + START PIN scan_in[0]
    + ORDERED
      flop_a\[0\] ( IN SI ) ( OUT QN )
      flop_a\[1\] ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[0] ;
  - chain_1
    + PARTITION chain_1
    + START PIN scan_in[1]
    + ORDERED
      flop_b\[0\] ( IN SI ) ( OUT QN )
      flop_b\[1\] ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[1] ;
  - chain_2
    + PARTITION chain_2
    + START PIN scan_in[2]
    + ORDERED
      flop_c\[0\] ( IN SI ) ( OUT QN )
      flop_c\[1\] ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[2] ;
  - chain_3
    + PARTITION chain_3
    + START PIN scan_in[3]
    + ORDERED
      flop_d\[2\] ( IN SI ) ( OUT QN )
      flop_d\[1\] ( IN SI ) ( OUT QN )
      flop_d\[0\] ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[3] ;
END SCANCHAINS

END DESIGN
