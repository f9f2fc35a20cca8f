    - net2985 ( macro_diode_1040 A ) ( u_line_buffer.u_l3.u_macro A_ADDR[1] ) ( wire3122 X ) + USE SIGNAL
      + ROUTED Metal3 ( 309600 300300 ) ( 312000 * )
      NEW Metal2 ( 312000 300300 ) ( * 320040 )
      NEW Metal2 ( 305760 151620 ) ( * 152040 )
      NEW Metal3 ( 305760 151620 ) ( 309120 * )
      NEW Metal2 ( 309120 135240 ) ( * 151620 )
      NEW Metal2 ( 309120 135240 ) ( 309360 * )
      NEW Metal2 ( 309360 133770 0 ) ( * 135240 )
      NEW Metal2 ( 309120 158340 ) ( 309600 * )
      NEW Metal2 ( 309120 151620 ) ( * 158340 )
      NEW Metal2 ( 309600 158340 ) ( * 300300 )
      NEW Metal2 ( 309600 300300 ) Via2_YX
      NEW Metal2 ( 312000 300300 ) Via2_YX
      NEW Metal1 ( 312000 320040 ) Via1_YY
      NEW Metal1 ( 305760 152040 ) Via1_YY
      NEW Metal2 ( 305760 151620 ) Via2_YX
      NEW Metal2 ( 309120 151620 ) Via2_YX
      NEW Metal2 ( 305760 152040 ) RECT ( -100 0 100 155 )  ;
