# Leaves scan_in[1] of partition 1 open, which cuts chain 3 of the top.
# check_floorplan must report the chain as broken under scan chains.
set pin [[[ord::get_db_block] findInst u_port1] findITerm {scan_in[1]}]
$pin disconnect
