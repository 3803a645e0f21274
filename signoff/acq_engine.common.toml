# the constraints' transition limit for data nets
[timing]
max_slew_ns = 0.75

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "fe_rst_n"]
modes = ["func"]
reason = "each reset port is asynchronous and enters only its own domain's two-flop reset synchronizer, which synchronizes assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.u_crossing.req_q", "u_capture.u_crossing.last_q", "u_capture.u_crossing.src_reset_q", "u_capture.u_crossing.src_cleared_q", "u_capture.u_crossing.dst_blocked_q", "u_ring.u_crossing.req_q", "u_ring.u_crossing.last_q", "u_ring.u_crossing.src_reset_q", "u_ring.u_crossing.src_cleared_q", "u_ring.u_crossing.dst_blocked_q"]
reason = "request and acknowledge toggles and the four flags of the reset bridge of each handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_capture.u_crossing.hold_q", "u_ring.u_crossing.hold_q"]
reason = "holding registers are loaded only while no request is outstanding and are read only when the synchronized request toggle differs from the last one seen"
