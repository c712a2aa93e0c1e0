# Lane 0 clock XNOR moved onto the one of lane 1
set block [ord::get_db_block]
set target [$block findInst u_lane1_clock.u_xnor]
[$block findInst u_lane0_clock.u_xnor] setLocation {*}[$target getLocation]
