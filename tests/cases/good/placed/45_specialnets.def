SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 1080 4000 ) ( 43740 4000 )
      NEW M9 1600 + SHAPE STRIPE ( 22410 2915 ) ( 22410 58915 ) ;
END SPECIALNETS
