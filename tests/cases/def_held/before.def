VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN evp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
COMPONENTS 4 ;
    - u_inv0 sg13g2_inv_1 + PLACED ( 1920 3780 ) N ;
    - u_inv1 sg13g2_inv_1 + PLACED ( 5760 3780 ) N ;
    - u_nand0 sg13g2_nand2_1 + PLACED ( 9600 3780 ) N ;
    - u_spare sg13g2_nand2_1 + PLACED ( 13440 3780 ) N ;
END COMPONENTS
NETS 4 ;
    - held_a ( u_inv0 Y ) ( u_inv1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 2400 5460 ) ( * 8820 )
      NEW Metal3 ( 2400 8820 ) ( 6240 * )
      NEW Metal2 ( 6240 5040 ) ( * 8820 )
      NEW Metal2 ( 2400 8820 ) Via2_YX
      NEW Metal2 ( 6240 8820 ) Via2_YX
      NEW Metal1 ( 2400 5460 ) Via1_XY
      NEW Metal1 ( 6240 5040 ) Via1_XY ;
    - held_b ( u_inv1 Y ) ( u_nand0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 6720 5460 ) ( * 6300 )
      NEW Metal3 ( 6720 6300 ) ( 10080 * )
      NEW Metal2 ( 10080 5040 ) ( * 6300 )
      NEW Metal2 ( 6720 6300 ) Via2_YX
      NEW Metal2 ( 10080 6300 ) Via2_YX
      NEW Metal1 ( 6720 5460 ) Via1_XY
      NEW Metal1 ( 10080 5040 ) Via1_XY ;
    - changed_c ( u_nand0 Y ) ( u_spare A ) + USE SIGNAL ;
    - changed_d ( u_spare Y ) + USE SIGNAL ;
END NETS
END DESIGN
