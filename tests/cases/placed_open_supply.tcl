# Ground pin of one cell left open
[[[ord::get_db_block] findInst u_lane0_clock.u_xnor] findITerm VSS] disconnect
