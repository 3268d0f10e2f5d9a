s/^\(  PIN\|  END\) rst_n$/\1 shutter_swapped/
s/^\(  PIN\|  END\) shutter$/\1 rst_n/
s/^\(  PIN\|  END\) shutter_swapped$/\1 shutter/
