# Netlist step of the functional ECO, sourced by flow/eco_layout.tcl. The router's own command pairs
# registers, macros and ports by name, proves equal nets with its solver, keeps every cell that still
# serves and gives new cells a place near their pins, which the flow then legalizes.
proc eco_take_netlist {netlist} {
  return [update_netlist $netlist]
}
