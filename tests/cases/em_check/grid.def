VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
VIAS 2 ;
    - ring_corner + VIARULE viagen67 + CUTSIZE 900 900 + LAYERS TopMetal1 TopVia2 TopMetal2 + CUTSPACING 1060 1060 + ENCLOSURE 590 590 590 590 + ROWCOL 2 2 ;
    - strap_end + VIARULE viagen56 + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + CUTSPACING 420 420 + ENCLOSURE 100 100 100 100 + ROWCOL 1 2 ;
END VIAS
COMPONENTS 2 ;
    - IO_BOND_vdd bondpad_70x70 + FIXED ( 0 165000 ) N ;
    - IO_BOND_vss bondpad_70x70 + FIXED ( 330000 125000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) ( IO_BOND_vdd pad ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE RING ( 100000 98000 ) ( 100000 302000 )
      NEW TopMetal1 4000 + SHAPE RING ( 300000 98000 ) ( 300000 302000 )
      NEW TopMetal2 4000 + SHAPE RING ( 98000 100000 ) ( 302000 100000 )
      NEW TopMetal2 4000 + SHAPE RING ( 98000 300000 ) ( 302000 300000 )
      NEW TopMetal1 0 + SHAPE RING ( 100000 100000 ) ring_corner
      NEW TopMetal1 0 + SHAPE RING ( 300000 100000 ) ring_corner
      NEW TopMetal1 0 + SHAPE RING ( 100000 300000 ) ring_corner
      NEW TopMetal1 0 + SHAPE RING ( 300000 300000 ) ring_corner
      NEW Metal5 2000 + SHAPE STRIPE ( 100000 200000 ) ( 300000 200000 )
      NEW Metal5 0 + SHAPE STRIPE ( 100000 200000 ) strap_end
      NEW Metal5 0 + SHAPE STRIPE ( 300000 200000 ) strap_end
      NEW TopMetal2 10000 + SHAPE IOWIRE ( 35000 200000 ) ( 100000 200000 )
      NEW TopMetal2 0 + SHAPE IOWIRE ( 100000 200000 ) ring_corner
      ;
    - VSS ( * VSS ) ( IO_BOND_vss pad ) + USE GROUND
      + ROUTED TopMetal1 4000 + SHAPE RING ( 120000 118000 ) ( 120000 282000 )
      NEW TopMetal1 4000 + SHAPE RING ( 280000 118000 ) ( 280000 282000 )
      NEW TopMetal2 4000 + SHAPE RING ( 118000 120000 ) ( 282000 120000 )
      NEW TopMetal2 4000 + SHAPE RING ( 118000 280000 ) ( 282000 280000 )
      NEW TopMetal1 0 + SHAPE RING ( 120000 120000 ) ring_corner
      NEW TopMetal1 0 + SHAPE RING ( 280000 120000 ) ring_corner
      NEW TopMetal1 0 + SHAPE RING ( 120000 280000 ) ring_corner
      NEW TopMetal1 0 + SHAPE RING ( 280000 280000 ) ring_corner
      NEW Metal5 2000 + SHAPE STRIPE ( 120000 160000 ) ( 280000 160000 )
      NEW Metal5 0 + SHAPE STRIPE ( 120000 160000 ) strap_end
      NEW Metal5 0 + SHAPE STRIPE ( 280000 160000 ) strap_end
      NEW TopMetal2 10000 + SHAPE IOWIRE ( 280000 160000 ) ( 365000 160000 )
      NEW TopMetal2 0 + SHAPE IOWIRE ( 280000 160000 ) ring_corner
      ;
END SPECIALNETS
END DESIGN
