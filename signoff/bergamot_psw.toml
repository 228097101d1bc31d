include = "signoff/bergamot_psw.limits.toml"
design = "design.json"
patience = 3

[vars]
flow = "build/flow"                  # the flow's work folder; -D flow=... for another run
variant = "eco"                      # the flow variant after the post-route ECO; -D variant=base before it
database = "6_final"                 # -D database=4_cts for the logic checks before routing

[files]
synth = "$flow/results/asap7/bergamot_psw/base/1_2_yosys.v"
odb = "$flow/results/asap7/bergamot_psw/$variant/$database.odb"
gds = "$flow/results/asap7/bergamot_psw/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bergamot_psw.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after the floorplan and global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awlen[4]", "axi_awlen[5]",
         "axi_awlen[6]", "axi_awlen[7]", "axi_awsize", "axi_awburst", "axi_awcache", "axi_awprot"]
reason = "every burst starts on a 16-byte beat and has at most 16 beats; size, burst type, cache and protection are fixed by the interface specification"

[[allow]]
what = "unread_input"
names = ["bin_rec0[72]", "bin_rec0[73]", "bin_rec0[74]", "bin_rec0[75]", "bin_rec0[76]", "bin_rec0[77]",
         "bin_rec0[78]", "bin_rec0[79]", "bin_rec0[80]", "bin_rec0[81]", "bin_rec0[82]", "bin_rec0[83]",
         "bin_rec1[72]", "bin_rec1[73]", "bin_rec1[74]", "bin_rec1[75]", "bin_rec1[76]", "bin_rec1[77]",
         "bin_rec1[78]", "bin_rec1[79]", "bin_rec1[80]", "bin_rec1[81]", "bin_rec1[82]", "bin_rec1[83]"]
reason = "record bits 83:72 lie between the fields and the bin and are ignored in every record type"

# CLOCK CROSSINGS
[[crossing]]
scheme = "reset"
from = ["g_rst_n"]
to = ["u_g_reset_sync.u_stage0", "u_g_reset_sync.u_stage1"]
reason = "gclk reset pin into its two-stage DFFASRHQN synchroniser: asynchronous assertion, synchronous release"

[[crossing]]
scheme = "reset"
from = ["f_rst_n"]
to = ["u_f_reset_sync.u_stage0", "u_f_reset_sync.u_stage1"]
reason = "fclk reset pin into its two-stage DFFASRHQN synchroniser: asynchronous assertion, synchronous release"

[[crossing]]
scheme = "reset"
from = ["u_async_fifo.f_rst_flag", "u_async_fifo.g_rst_flag"]
reason = "each domain's reset state, passed to the other domain through a two-stage synchroniser for the FIFO's reset handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_async_fifo.data_rptr_gray", "u_async_fifo.data_wptr_gray", "u_async_fifo.error_toggle",
        "u_async_fifo.f_state", "u_async_fifo.g_ack", "u_async_fifo.hdr_rptr_gray", "u_async_fifo.hdr_wptr_gray",
        "u_async_fifo.resp_count_gray"]
reason = "Gray-coded FIFO pointers and the write-response count, and single-bit toggles and handshake states, each through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_async_fifo.hdr_mem"]
to = ["u_axi_writer.aw_addr", "u_axi_writer.aw_len", "u_axi_writer.desc_len", "u_axi_writer.desc_strb"]
reason = "burst headers are read on fclk only after the synchronised header write pointer has passed them"
