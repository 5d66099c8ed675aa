VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 100000 ) ;
COMPONENTS 0 ;
END COMPONENTS
NETS 10 ;
    - clock_trunk_0_net ( clock_trunk_0 X ) ( clock_trunk_1 A ) + USE CLOCK
      + ROUTED Metal5 ( 10000 50000 ) ( 310000 * )
      NEW Metal4 ( 310000 50000 ) ( * 60000 ) Via4_YX
      NEW Metal4 ( 10000 50000 ) Via4_YX ;
    - clknet_leaf_0 ( clkbuf_leaf_0 X ) ( u_a.state\[0\]$_DFF_P_ CLK ) ( u_a.state\[1\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED Metal3 ( 20000 40000 ) ( 60000 * )
      NEW Metal2 ( 60000 40000 ) ( * 44000 ) Via2_YX
      NEW Metal1 ( 20000 40000 ) Via1_XY ;
    - net_m2_short ( _101_ Y ) ( _102_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( * 6000 )
      NEW Metal1 ( 1000 1000 ) Via1_XY
      NEW Metal1 ( 1000 6000 ) Via1_XY ;
    - net_m2_long ( _103_ Y ) ( _104_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 2000 1000 ) ( * 91000 )
      NEW Metal3 ( 2000 91000 ) ( 4000 * ) Via2_YX
      NEW Metal1 ( 2000 1000 ) Via1_XY ;
    - net_m3_short ( _105_ Y ) ( _106_ A ) + USE SIGNAL
      + ROUTED Metal3 ( 5000 3000 ) ( 12000 * )
      NEW Metal2 ( 5000 3000 ) Via2_YX
      NEW Metal2 ( 12000 3000 ) Via2_YX ;
    - net_m3_long ( _107_ Y ) ( _108_ A ) + USE SIGNAL
      + ROUTED Metal3 ( 5000 8000 ) ( 185000 * )
      NEW Metal2 ( 5000 8000 ) Via2_YX
      NEW Metal2 ( 185000 8000 ) Via2_YX ;
    - net_m4_short ( _109_ Y ) ( _110_ A ) + USE SIGNAL
      + ROUTED Metal4 ( 20000 10000 ) ( * 30000 )
      NEW Metal3 ( 20000 10000 ) Via3_XY
      NEW Metal3 ( 20000 30000 ) Via3_XY ;
    - net_m4_long ( _111_ Y ) ( _112_ A ) + USE SIGNAL
      + ROUTED Metal4 ( 30000 2000 ) ( * 98000 )
      NEW Metal3 ( 30000 2000 ) Via3_XY
      NEW Metal3 ( 30000 98000 ) Via3_XY ;
    - net_m5_short ( _113_ Y ) ( _114_ A ) + USE SIGNAL
      + ROUTED Metal5 ( 40000 20000 ) ( 90000 * )
      NEW Metal4 ( 40000 20000 ) Via4_YX
      NEW Metal4 ( 90000 20000 ) Via4_YX ;
    - net_m5_long ( _115_ Y ) ( _116_ A ) + USE SIGNAL
      + ROUTED Metal5 ( 40000 70000 ) ( 390000 * )
      NEW Metal4 ( 40000 70000 ) Via4_YX
      NEW Metal4 ( 390000 70000 ) Via4_YX ;
END NETS
END DESIGN
