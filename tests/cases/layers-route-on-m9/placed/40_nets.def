NETS 3 ;
    - core_clk ( PIN core_clk ) ( scan_flop_0 CLK ) ( scan_flop_1 CLK ) + USE CLOCK ;
    - inverter_net_0 ( scan_flop_0 QN ) ( inverter_0 A )
      + ROUTED M2 ( 13500 2160 ) ( 31400 * )
      NEW M3 ( 31400 2160 ) ( * 3780 )
      NEW M9 ( 31400 3780 ) ( 20000 * ) ;
    - word_in0_valid ( PIN word_in0_valid ) ( hold_buffer_0 A ) + USE SIGNAL ;
END NETS
