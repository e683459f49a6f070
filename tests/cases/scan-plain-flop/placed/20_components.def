COMPONENTS 35 ;
    - lane\[0\].expander.value_store.macro fakeregfile_128x64 + FIXED ( 4320 1620 ) FN ;
    - lane\[0\].reassembler.shadow.macro fakeregfile_128x64 + FIXED ( 15660 1620 ) N ;
    - queue.overflow.macro fakeregfile_128x64 + FIXED ( 23220 2700 ) FN ;
    - lane\[0\].expander.boundary_map.macro fakeram7_128x64 + FIXED ( 34560 1620 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + SOURCE DIST + FIXED ( 1188 1080 ) N ;
    - scan_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 12420 2160 ) N ;
    - scan_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 12420 2970 ) FS ;
    - scan_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 12420 3780 ) N ;
    - scan_flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 12420 4590 ) FS ;
    - scan_flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 12420 5400 ) N ;
    - scan_flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 12420 6210 ) FS ;
    - scan_flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 12420 7020 ) N ;
    - scan_flop_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 12420 7830 ) FS ;
    - scan_flop_8 SDFHx1_ASAP7_75t_L + PLACED ( 12420 8640 ) N ;
    - scan_flop_9 SDFHx1_ASAP7_75t_L + PLACED ( 12420 9450 ) FS ;
    - scan_flop_10 SDFHx1_ASAP7_75t_L + PLACED ( 12420 10260 ) N ;
    - scan_flop_11 SDFHx1_ASAP7_75t_L + PLACED ( 12420 11070 ) FS ;
    - scan_flop_12 SDFHx1_ASAP7_75t_L + PLACED ( 12420 11880 ) N ;
    - scan_flop_13 SDFHx1_ASAP7_75t_L + PLACED ( 12420 12690 ) FS ;
    - scan_flop_14 SDFHx1_ASAP7_75t_L + PLACED ( 12420 13500 ) N ;
    - scan_flop_15 SDFHx1_ASAP7_75t_L + PLACED ( 12420 14310 ) FS ;
    - inverter_0 INVx1_ASAP7_75t_L + PLACED ( 31320 3780 ) N ;
    - inverter_1 INVx1_ASAP7_75t_L + PLACED ( 31320 4050 ) FS ;
    - inverter_2 INVx1_ASAP7_75t_L + PLACED ( 31320 4320 ) N ;
    - inverter_3 INVx1_ASAP7_75t_L + PLACED ( 31320 4590 ) FS ;
    - inverter_4 INVx1_ASAP7_75t_L + PLACED ( 31320 4860 ) N ;
    - inverter_5 INVx1_ASAP7_75t_L + PLACED ( 31320 5130 ) FS ;
    - inverter_6 INVx1_ASAP7_75t_L + PLACED ( 31320 5400 ) N ;
    - inverter_7 INVx1_ASAP7_75t_L + PLACED ( 31320 5670 ) FS ;
    - fast_inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 13986 2430 ) FS ;
    - fast_inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 13986 3240 ) N ;
    - fast_inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 13986 4050 ) FS ;
    - hold_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 31320 6480 ) N ;
END COMPONENTS
