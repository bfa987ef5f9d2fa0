[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[[timing.port]]
name = ["scan_in", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# scan ports in func mode: scan_en is 0, a nominal budget keeps them timed
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.4]

# functional ports in shift mode: the tester's 4 ns
[[timing.port]]
name = ["rsp_valid", "rsp_data", "req_ready", "il*_credit", "psel", "penable", "pwrite", "paddr", "pwdata"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["rsp_ready", "req_valid", "req_data", "il*_valid", "il*_data", "prdata", "pready", "pslverr"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# crossings of the APB port and the resets (plan, Clocks, resets and modes)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "the core reset passes through its own two-stage synchronizer, so the core sees both its edges two cycles later as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1"]
reason = "the APB reset passes through its own two-stage synchronizer, so the APB slave sees both its edges two cycles later as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge", "u_apb.down", "u_apb.down_acknowledge"]
reason = "the four-phase handshakes of an APB access and of a core reset, each level through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_write", "u_apb.access_address", "u_apb.access_write_data"]
reason = "held from before the request rises until the acknowledge is seen, and read only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_apb.read_data"]
reason = "loaded with the access and held until the request falls; prdata takes it only when the synchronized acknowledge is high"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the byte address's bits 1:0 are ignored, and no writable register field lies above bit 10 (interface, Tile registers)"
