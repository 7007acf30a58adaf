include = "signoff/julgoldite_ilc.limits.toml"
design = "design.json"
patience = 6

# the flow's build folder; another layout is judged with -D layout=FOLDER
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# AXI inputs that the controller takes and does not read
[[allow]]
what = "unread_input"
names = ["fab0_araddr[0]", "fab0_araddr[1]", "fab0_araddr[2]", "fab0_araddr[3]", "fab0_araddr[4]",
  "fab1_araddr[0]", "fab1_araddr[1]", "fab1_araddr[2]", "fab1_araddr[3]", "fab1_araddr[4]",
  "fab0_awaddr[0]", "fab0_awaddr[1]", "fab0_awaddr[2]", "fab0_awaddr[3]", "fab0_awaddr[4]",
  "fab1_awaddr[0]", "fab1_awaddr[1]", "fab1_awaddr[2]", "fab1_awaddr[3]", "fab1_awaddr[4]",
  "fab0_arcache", "fab0_arprot", "fab0_arqos", "fab1_arcache", "fab1_arprot", "fab1_arqos",
  "fab0_awcache", "fab0_awprot", "fab0_awqos", "fab1_awcache", "fab1_awprot", "fab1_awqos",
  "fab0_arlock", "fab0_awlock", "fab1_arlock", "fab1_awlock", "fab0_wlast", "fab1_wlast"]
reason = "a transfer is aligned down to its 32-byte beat; the cache, protection and quality fields carry nothing that the controller acts on; an exclusive access is served as a normal one; W beats are counted from AWLEN"

# Test mode: the reset synchronizers pass the port's level and the tester holds each reset and test_domain
# steady for a whole pattern, so these reach registers directly in capture.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_fabric_n", "rst_memory_n", "rst_ring_n", "test_domain"]
reason = "in test mode the resets bypass their synchronizers and, like test_domain, stay fixed while a pattern is captured"

# Reset ports, each through a two-stage synchronizer in every domain that sees it
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_fabric_n", "rst_memory_n", "rst_ring_n"]
reason = "asynchronous assertion, release through ilc_reset_sync in each domain"

# Gray pointers, flush and handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_bank*.write_copy_gray", "u_bank*.write_fabric_gray", "u_channel*.flush", "u_channel*.sent_gray",
  "u_channel*.u_command_fifo.read_gray", "u_channel*.u_command_fifo.write_gray", "u_channel*.u_write_fifo.read_gray",
  "u_channel*.u_write_fifo.write_gray", "u_region.station_acknowledge", "u_region.unit_request",
  "u_station.station_request", "u_station.unit_acknowledge"]
reason = "Gray-coded FIFO and ring pointers, the flush level and the four-phase handshake levels, each through ilc_sync"

# Words held stable while their pointer or request crosses
[[crossing]]
scheme = "qualified"
from = ["u_channel*.u_command_fifo.storage", "u_channel*.u_write_fifo.storage", "u_region.unit_message",
  "u_station.station_message", "u_bank*.pair_error"]
reason = "FIFO words and per-entry error bits are read only behind the synchronized write pointer; handshake messages are held while request or acknowledge is high"

# the reorder SRAM; the kit ships a typical view only and a model with other pins
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
