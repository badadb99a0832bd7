# Scan chains of abelia_sc, written by scripts/scan_chains.tcl from abelia_sc.odb
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abelia_sc ;

SCANCHAINS 5 ;
  - chain_0
    + PARTITION chain_0
    + START PIN scan_in[0]
    + ORDERED
      u_tile_00 ( IN scan_in[0] ) ( OUT scan_out[0] ) ( BITS 2 )
      u_tile_01 ( IN scan_in[0] ) ( OUT scan_out[0] ) ( BITS 2 )
    + STOP PIN scan_out[0] ;
  - chain_1
    + PARTITION chain_1
    + START PIN scan_in[1]
    + ORDERED
      u_tile_00 ( IN scan_in[1] ) ( OUT scan_out[1] ) ( BITS 2 )
      u_tile_01 ( IN scan_in[1] ) ( OUT scan_out[1] ) ( BITS 2 )
    + STOP PIN scan_out[1] ;
  - chain_2
    + PARTITION chain_2
    + START PIN scan_in[2]
    + ORDERED
      u_tile_00 ( IN scan_in[2] ) ( OUT scan_out[2] ) ( BITS 2 )
      u_tile_01 ( IN scan_in[2] ) ( OUT scan_out[2] ) ( BITS 2 )
    + STOP PIN scan_out[2] ;
  - chain_3
    + PARTITION chain_3
    + START PIN scan_in[3]
    + ORDERED
      u_tile_00 ( IN scan_in[3] ) ( OUT scan_out[3] ) ( BITS 3 )
      u_tile_01 ( IN scan_in[3] ) ( OUT scan_out[3] ) ( BITS 3 )
    + STOP PIN scan_out[3] ;
  - chain_4
    + PARTITION chain_4
    + START PIN scan_in[4]
    + ORDERED
      top_flop\[0\] ( IN SI ) ( OUT QN )
      top_flop\[1\] ( IN SI ) ( OUT QN )
      top_flop\[2\] ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[4] ;
END SCANCHAINS

END DESIGN
