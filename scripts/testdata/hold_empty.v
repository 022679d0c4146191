// Structural netlist of the small case with its module left out
