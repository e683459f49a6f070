SCANCHAINS 16 ;
    - chain_0
      + START PIN scan_in[0]
      + FLOPPED scan_flop_0 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[0] ;
    - chain_1
      + START PIN scan_in[1]
      + FLOPPED scan_flop_1 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[1] ;
    - chain_2
      + START PIN scan_in[2]
      + FLOPPED scan_flop_2 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[2] ;
    - chain_3
      + START PIN scan_in[3]
      + FLOPPED scan_flop_3 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[3] ;
    - chain_4
      + START PIN scan_in[4]
      + FLOPPED scan_flop_4 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[4] ;
    - chain_5
      + START PIN scan_in[5]
      + FLOPPED scan_flop_5 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[5] ;
    - chain_6
      + START PIN scan_in[6]
      + FLOPPED scan_flop_6 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[6] ;
    - chain_7
      + START PIN scan_in[7]
      + FLOPPED scan_flop_7 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[7] ;
    - chain_8
      + START PIN scan_in[8]
      + FLOPPED scan_flop_8 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[8] ;
    - chain_9
      + START PIN scan_in[9]
      + FLOPPED scan_flop_9 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[9] ;
    - chain_10
      + START PIN scan_in[10]
      + FLOPPED scan_flop_10 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[10] ;
    - chain_11
      + START PIN scan_in[11]
      + FLOPPED scan_flop_11 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[11] ;
    - chain_12
      + START PIN scan_in[12]
      + FLOPPED scan_flop_12 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[12] ;
    - chain_13
      + START PIN scan_in[13]
      + FLOPPED scan_flop_13 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[13] ;
    - chain_14
      + START PIN scan_in[14]
      + FLOPPED scan_flop_14 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[14] ;
    - chain_15
      + START PIN scan_in[15]
      + FLOPPED scan_flop_15 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[15] ;
END SCANCHAINS
