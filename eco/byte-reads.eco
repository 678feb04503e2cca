# Release 1.3 as pin moves on release 1.2's netlist: "connect INSTANCE PIN NET" takes the pin off its
# net and onto NET, which is made when it does not exist, and "reroute NET" routes a net again without
# a change of pins. The specification's plan for release 1.3 derives each line.

# Narrow read: byte, or halfword with haddr[0] low, while the core is up
connect spare_i103_nor2_0 A hsize_2__port_buffered
connect spare_i103_nor2_0 B hsize_1__port_buffered
connect spare_i103_nor2_0 Y eco2_narrow_size
connect spare_i103_nor2_1 A net42811
connect spare_i103_nor2_1 B hwrite_port_buffered
connect spare_i103_nor2_1 Y eco2_read_core_up
connect spare_i103_nand2_0 A eco2_narrow_size
connect spare_i103_nand2_0 B eco2_read_core_up
connect spare_i103_nand2_0 Y eco2_narrow_read_n
connect spare_i103_aoi21_0 A1 hsize_0__port_buffered
connect spare_i103_aoi21_0 A2 haddr_0__port_buffered
connect spare_i103_aoi21_0 B1 eco2_narrow_read_n
connect spare_i103_aoi21_0 Y eco2_narrow_read_fits

# Accepted transfer: release 1.2's term or a narrow read
connect spare_i103_mux2_0 S eco2_narrow_read_fits
connect spare_i103_mux2_0 A0 _053205_
connect spare_i103_mux2_0 A1 eco2_narrow_read_fits
connect spare_i103_mux2_0 X eco2_access_fits
connect _127637_ A2 eco2_access_fits
connect _127640_ A1 eco2_access_fits

# ID version 3: ID[8] joins the read value through the tied input of bit 8's first term, from the ID
# decode already gated by reg_req for ID[9]
connect _109907_ C1 eco_net45806

# The C1 pin sits in a pocket closed by band_count[8]'s wiring, open only towards the old tie; that
# net is routed again to make way
reroute u_regs.band_count[8]
