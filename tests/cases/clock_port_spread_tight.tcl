# Clock report bounds that allow port registers only 1 ps from their clock's mean, which clock_report must refuse
set port_spread_share 0.0
set port_spread_least_ps 1.0
