# ============================================================================
# jicin_ec.common.toml : sign-off settings shared by every release
# ============================================================================

# axi_clk is core_clk divided by two with aligned rising edges, timed with
# it as one system ("Jicin-EC echo canceller", section 2.1)
related_clocks = [["axi_clk", "core_clk"]]

# Macros: kit views with typical timing only, and the project's own
# simulation models with plain writes
[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["rtl/models/fakeregfile_32x46.sv"]

# Word addresses, as "Jicin-EC ports and registers", section 4 (Register
# access), defines them
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word-addressed and address bits [1:0] are ignored"

# Crossings of the FIFO pairs and resets ("Jicin-EC echo canceller",
# sections 2.2 and 2.3)
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wgray_q", "u_rx_fifo.rgray_q", "u_tx_fifo.wgray_q", "u_tx_fifo.rgray_q",
        "u_sequencer.request_q", "u_rx_fifo.wr_hold_echo", "u_tx_fifo.wr_hold_echo",
        "u_rx_fifo.overflow_toggle_q"]
reason = "Gray pointers, the pair hold request and its echo, and the overflow toggle, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.mem_q", "u_tx_fifo.mem_q"]
to = ["u_rx_fifo.rdata_o", "u_tx_fifo.rdata_o"]
reason = "a FIFO word is read only after its write pointer has passed u_wptr_sync"

[[crossing]]
scheme = "reset"
from = ["u_rx_rst_sync.stage_q[1]", "u_tx_rst_sync.stage_q[1]"]
reason = "a released converter reset holds the core side of its pair through u_rx_converter_sync or u_tx_converter_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.stage_q"]
reason = "asserted asynchronously, released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_rst_sync.stage_q"]
reason = "asserted asynchronously, released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_rst_sync.stage_q"]
reason = "asserted asynchronously, released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_rst_sync.stage_q"]
reason = "asserted asynchronously, released through its two-stage synchronizer"

# Scan chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after placement"
