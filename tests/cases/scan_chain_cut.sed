# the first scan flop in the netlist loses its scan input
0,/\.SCD([^)]*)/s//.SCD()/
