COMPONENTS 32 ;
    - lane\[0\].expander.value_store.macro fakeregfile_128x64 ;
    - lane\[0\].reassembler.shadow.macro fakeregfile_128x64 ;
    - queue.overflow.macro fakeregfile_128x64 ;
    - lane\[0\].expander.boundary_map.macro fakeram7_128x64 ;
    - scan_flop_0 SDFHx1_ASAP7_75t_L ;
    - scan_flop_1 SDFHx1_ASAP7_75t_L ;
    - scan_flop_2 SDFHx1_ASAP7_75t_L ;
    - scan_flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 12420 ) N ;
    - scan_flop_4 SDFHx1_ASAP7_75t_L ;
    - scan_flop_5 SDFHx1_ASAP7_75t_L ;
    - scan_flop_6 SDFHx1_ASAP7_75t_L ;
    - scan_flop_7 SDFHx1_ASAP7_75t_L ;
    - scan_flop_8 SDFHx1_ASAP7_75t_L ;
    - scan_flop_9 SDFHx1_ASAP7_75t_L ;
    - scan_flop_10 SDFHx1_ASAP7_75t_L ;
    - scan_flop_11 SDFHx1_ASAP7_75t_L ;
    - scan_flop_12 SDFHx1_ASAP7_75t_L ;
    - scan_flop_13 SDFHx1_ASAP7_75t_L ;
    - scan_flop_14 SDFHx1_ASAP7_75t_L ;
    - scan_flop_15 SDFHx1_ASAP7_75t_L ;
    - inverter_0 INVx1_ASAP7_75t_L ;
    - inverter_1 INVx1_ASAP7_75t_L ;
    - inverter_2 INVx1_ASAP7_75t_L ;
    - inverter_3 INVx1_ASAP7_75t_L ;
    - inverter_4 INVx1_ASAP7_75t_L ;
    - inverter_5 INVx1_ASAP7_75t_L ;
    - inverter_6 INVx1_ASAP7_75t_L ;
    - inverter_7 INVx1_ASAP7_75t_L ;
    - fast_inverter_0 INVx1_ASAP7_75t_SL ;
    - fast_inverter_1 INVx1_ASAP7_75t_SL ;
    - fast_inverter_2 INVx1_ASAP7_75t_SL ;
    - hold_buffer_0 BUFx2_ASAP7_75t_L ;
END COMPONENTS
