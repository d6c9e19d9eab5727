# The example record applied to the routed 937.5 MHz top's DEF: the NOR2 and flop of spare_05 off
# their tie, a new net between them, and the two inverters moved to the flop's output and the tie
s/^NETS 18798 ;/NETS 18799 ;/
s/^\(    - _01405_ \)( _09357_ A )/\1( spare_05_nor2 A )/
s/^\(    - _01414_ \)( _09366_ A )/\1( spare_05_nor2 B )/
s/^\(    - spare_05_flop_scan_loop ( spare_05_flop QN )\)/\1 ( _09357_ A )/
s/^\(    - spare_05_zero ( spare_05_tielo L )\)/\1 ( _09366_ A )/
s/ ( spare_05_nor2 A ) ( spare_05_nor2 B )//
s/ ( spare_05_flop D )\( + USE SIGNAL\)/\1/
/^    - spare_05_one /i\    - eco_flush_address_match ( spare_05_nor2 Y ) ( spare_05_flop D ) + USE SIGNAL ;
