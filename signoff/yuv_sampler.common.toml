# ============================================================================
# yuv_sampler.common.toml
# Sign-off settings shared by the base and ECO blocks
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/yuv_sampler_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/yuv_sampler_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan port budgets in functional mode
# ----------------------------------------------------------------------------

# The specification budgets the scan ports in shift mode only. In func the
# last flop of each chain still drives scan_out, so the flow gives the scan
# ports a budget of a third of a core period, and a ring chain at the ring's.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload_full"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["res_data[15]", "res_data[31]", "res_data[47]", "res_data[79]", "res_data[95]", "res_data[111]"]
reason = "sign bits of the R, G and B results, which are clamped to 0 or more, so always 0"

[[allow]]
what   = "constant_output"
names  = ["tex_req_data[41]", "tex_req_data[42]", "tex_req_data[43]", "tex_req_data[44]", "tex_req_data[45]",
          "tex_req_data[46]", "tex_req_data[47]", "tex_req_data[48]", "tex_req_data[49]", "tex_req_data[50]",
          "tex_req_data[51]", "tex_req_data[52]", "tex_req_data[53]", "tex_req_data[54]", "tex_req_data[55]",
          "tex_req_data[56]", "tex_req_data[57]", "tex_req_data[58]", "tex_req_data[59]", "tex_req_data[60]",
          "tex_req_data[61]", "tex_req_data[62]", "tex_req_data[105]", "tex_req_data[106]",
          "tex_req_data[107]", "tex_req_data[108]", "tex_req_data[109]", "tex_req_data[110]",
          "tex_req_data[111]", "tex_req_data[112]", "tex_req_data[113]", "tex_req_data[114]",
          "tex_req_data[115]", "tex_req_data[116]", "tex_req_data[117]", "tex_req_data[118]",
          "tex_req_data[119]", "tex_req_data[120]", "tex_req_data[121]", "tex_req_data[122]",
          "tex_req_data[123]", "tex_req_data[124]", "tex_req_data[125]", "tex_req_data[126]",
          "tex_req_data[169]", "tex_req_data[170]", "tex_req_data[171]", "tex_req_data[172]",
          "tex_req_data[173]", "tex_req_data[174]", "tex_req_data[175]", "tex_req_data[176]",
          "tex_req_data[177]", "tex_req_data[178]", "tex_req_data[179]", "tex_req_data[180]",
          "tex_req_data[181]", "tex_req_data[182]", "tex_req_data[183]", "tex_req_data[184]",
          "tex_req_data[185]", "tex_req_data[186]", "tex_req_data[187]", "tex_req_data[188]",
          "tex_req_data[189]", "tex_req_data[190]"]
reason = "texel request slots: the lane field's upper bit (two lanes) and the reserved bits [62:42], which are 0"

[[allow]]
what   = "unread_input"
names  = ["pix_req_data[212]", "pix_req_data[213]", "pix_req_data[214]", "pix_req_data[215]",
          "pix_req_data[216]", "pix_req_data[217]", "pix_req_data[218]", "pix_req_data[219]",
          "pix_req_data[220]", "pix_req_data[221]", "pix_req_data[222]", "pix_req_data[223]",
          "pix_req_data[224]", "pix_req_data[225]", "pix_req_data[226]", "pix_req_data[227]",
          "pix_req_data[228]", "pix_req_data[229]", "pix_req_data[230]", "pix_req_data[231]",
          "pix_req_data[232]", "pix_req_data[233]", "pix_req_data[234]", "pix_req_data[235]",
          "pix_req_data[236]", "pix_req_data[237]", "pix_req_data[238]", "pix_req_data[239]",
          "pix_req_data[240]", "pix_req_data[241]", "pix_req_data[242]", "pix_req_data[243]",
          "pix_req_data[244]", "pix_req_data[245]", "pix_req_data[246]", "pix_req_data[247]",
          "pix_req_data[248]", "pix_req_data[249]", "pix_req_data[250]", "pix_req_data[251]",
          "pix_req_data[252]", "pix_req_data[253]", "pix_req_data[254]", "pix_req_data[255]",
          "pix_req_data[468]", "pix_req_data[469]", "pix_req_data[470]", "pix_req_data[471]",
          "pix_req_data[472]", "pix_req_data[473]", "pix_req_data[474]", "pix_req_data[475]",
          "pix_req_data[476]", "pix_req_data[477]", "pix_req_data[478]", "pix_req_data[479]",
          "pix_req_data[480]", "pix_req_data[481]", "pix_req_data[482]", "pix_req_data[483]",
          "pix_req_data[484]", "pix_req_data[485]", "pix_req_data[486]", "pix_req_data[487]",
          "pix_req_data[488]", "pix_req_data[489]", "pix_req_data[490]", "pix_req_data[491]",
          "pix_req_data[492]", "pix_req_data[493]", "pix_req_data[494]", "pix_req_data[495]",
          "pix_req_data[496]", "pix_req_data[497]", "pix_req_data[498]", "pix_req_data[499]",
          "pix_req_data[500]", "pix_req_data[501]", "pix_req_data[502]", "pix_req_data[503]",
          "pix_req_data[504]", "pix_req_data[505]", "pix_req_data[506]", "pix_req_data[507]",
          "pix_req_data[508]", "pix_req_data[509]", "pix_req_data[510]", "pix_req_data[511]"]
reason = "reserved bits [255:212] of each pixel of a request beat, which the block ignores"

[[allow]]
what   = "unread_input"
names  = ["tex_rtn_data[84]", "tex_rtn_data[169]", "tex_rtn_data[254]", "tex_rtn_data[255]"]
reason = "reserved bit 84 of each return slot and bit 255 of the return beat, which the block ignores"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.u_node.commit_request"]
reason = "commit request, a level of the four-phase handshake, into u_request_sync in the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.u_commit.commit_acknowledge"]
reason = "commit acknowledge, a level of the four-phase handshake, into u_acknowledge_sync in the ring domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.u_commit.commit_armed"]
reason = "commit armed, low from a core reset until the core has seen the request low, into u_armed_sync in the ring domain"

[[crossing]]
scheme = "qualified"
from   = ["u_config.u_node.alpha", "u_config.u_node.aniso_limit", "u_config.u_node.c_offset",
          "u_config.u_node.g_coefficient[*].value", "u_config.u_node.lod_bias", "u_config.u_node.lod_max",
          "u_config.u_node.lod_min", "u_config.u_node.shadow", "u_config.u_node.y_offset"]
reason = "shadow registers, held by the ring from the request until the acknowledge returns; the pending set's clock gate opens on the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.meta", "u_core_reset.rst_n_out"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.meta", "u_ring_reset.rst_n_out"]
modes  = ["func"]
reason = "ring reset, asserted asynchronously and released through reset_sync"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/pass_through_one_stage.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/acknowledge_before_copy.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/early_texel_credit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/registered_result_ready.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ready_before_commit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ring_forward_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/commit_waits_for_drain.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/copy_before_armed.patch"
fails = "bench"

# The design's bench holds the block at two lanes, where the fault changes
# nothing, so the one-lane build of the same bench catches it.
[[fault]]
patch   = "tests/faults/one_lane_result_entries.patch"
command = "scripts/one_lane_bench.sh"
says    = "FAIL one-lane bench"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/yuv_sampler/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/yuv_sampler/$variant/6_final.odb"
gds   = "build/flow/results/asap7/yuv_sampler/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# make views writes these from the judged block into build/views/.
[[rebuilt]]
committed = "views/yuv_sampler.lef"
built     = "build/views/yuv_sampler.lef"

[[rebuilt]]
committed = "views/yuv_sampler_ss.lib"
built     = "build/views/yuv_sampler_ss.lib"

[[rebuilt]]
committed = "views/yuv_sampler_ff.lib"
built     = "build/views/yuv_sampler_ff.lib"
