// ------------------------------------------------------------------------
// lint.vlt  Verilator lint waivers for the RTL
// ------------------------------------------------------------------------

`verilator_config

// AHB-Lite inputs that this slave never needs
lint_off -rule UNUSEDSIGNAL -file "*/pcl_ahb_regs.v" -match "*haddr*"
lint_off -rule UNUSEDSIGNAL -file "*/pcl_ahb_regs.v" -match "*htrans*"
lint_off -rule UNUSEDSIGNAL -file "*/pcl_top.v" -match "*hburst*"
lint_off -rule UNUSEDSIGNAL -file "*/pcl_top.v" -match "*hprot*"

// Scan inputs are joined after placement
lint_off -rule UNUSEDSIGNAL -file "*/pcl_top.v" -match "*scan_in*"

// Outputs of the last partition and the last merge stage that nothing reads
lint_off -rule UNUSEDSIGNAL -file "*/pcl_top.v" -match "*hop_valid*"
lint_off -rule UNUSEDSIGNAL -file "*/pcl_top.v" -match "*hop_key*"
lint_off -rule UNUSEDSIGNAL -file "*/pcl_top.v" -match "*part_hit_valid*"
lint_off -rule UNUSEDSIGNAL -file "*/pcl_top.v" -match "*list_stop*"
