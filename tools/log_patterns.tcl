# messages of the router's log that the layout stages read
set ::route_reserve_edges_pattern {GRT-9010\] (\d+) gcell edges exceed}
set ::route_reserve_free_pattern {GRT-9010\][^\n]*all have free tracks}
