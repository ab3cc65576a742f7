# Serles-BTK sign-off settings that every release shares

# pad cells' Liberty beside the kit's standard cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# scan ports, timed in shift only, against the group clocks at 25 MHz
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# The board load of 5 pF lies above the pads' own Liberty limits (0.5 to
# 2.6 pF, 1.2 to 3.5 ns) but inside their tables, which reach 10 pF.
[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "board side of the pad cells, driven or loaded as the specification's board"

# The layout is built on the flow platform's views, whose I/O LEF holds the
# pad ring's cells, corners and bond pads beside the standard cells.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# lockup latches between the shift groups of each chain, open while their
# group's clock is low
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches at the three group crossings of each chain"

# Clock-domain crossings and asynchronous inputs, functional modes first
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_test_ctrl.phase"]
modes = ["func", "bist"]
reason = "the shift phase counter is held at 0 outside shift, so the release of its reset changes nothing"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_regfile.pix_path_reset", "u_core.u_pix_port.u_fifo.write_ready"]
modes = ["func", "bist"]
reason = "chip reset, pixel path reset and FIFO write-ready, each released through a two-flop reset synchronizer of the receiving domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regfile.port_run"]
modes = ["bist"]
reason = "in bist the pixel port is held stopped, and the run bit reaches only the reset of its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_test_ctrl.u_cs_sync.first_stage"]
modes = ["func", "bist"]
reason = "chip select level seen by the core clock to arm the SPI after reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pix_port.u_fifo.read_gray", "u_core.u_pix_port.u_fifo.write_gray",
        "u_core.u_regfile.port_run", "u_core.u_regfile.win_toggle",
        "u_core.u_spi_slave.ack_toggle", "u_core.u_spi_slave.read_toggle", "u_core.u_spi_slave.write_toggle"]
modes = ["func", "bist"]
reason = "Gray FIFO pointers, the port run bit and the window, request and acknowledge toggles, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pix_port.u_fifo.storage"]
modes = ["func", "bist"]
reason = "FIFO words are read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regfile.win_col", "u_core.u_regfile.win_row", "u_core.u_regfile.win_width", "u_core.u_regfile.win_height"]
modes = ["func", "bist"]
reason = "the window is taken by the pixel clock only on a synchronized window toggle, and held by the host until then"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.write_data", "u_core.u_spi_slave.write_addr", "u_core.u_spi_slave.write_space",
        "u_core.u_spi_slave.read_addr", "u_core.u_spi_slave.read_space"]
modes = ["func", "bist"]
reason = "SPI request fields are held from the request toggle until its synchronized copy loads them into the core"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.read_data"]
modes = ["func", "bist"]
reason = "read data are loaded into the shift register only once the synchronized acknowledge matches the request"

[[crossing]]
scheme = "other"
from = ["spi_cs_n", "u_core.u_test_ctrl.spi_armed", "u_core.u_test_ctrl.wake"]
modes = ["func", "bist"]
reason = "asynchronous frame and wake-up resets of the SPI shift logic, which change only while spi_sck is idle (interface specification, SPI timing)"

# test modes
[[crossing]]
scheme = "other"
from = ["rst_n", "pix_data", "pix_fval", "pix_lval", "spi_mosi", "spi_cs_n"]
modes = ["capture"]
reason = "in capture test mode routes rst_n straight to the reset pins, and the tester holds the sensor and SPI inputs still around the capture edge"
