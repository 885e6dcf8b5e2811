# FLOORPLAN
UTILIZATION = 0.52
ASPECT = 1.5                     # width over height, long side east-west
# The outline was fixed at RTL freeze from the synthesized area at this utilization, and later RTL keeps it.
DIE_UM = (2650.08, 1765.26)
MACRO_AREA_UM2 = 1.320e6
SITE = "CoreSite"
CORE_MARGIN_X = 10.08            # 21 sites
CORE_MARGIN_Y = 11.34            # 3 rows

PAYLOAD_MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
LINK_MACRO = "RM_IHPSG13_2P_256x16_c2_bm_bist"
RAM_CHANNEL = 90.0               # between the two bank rows of a port
MACRO_GAP = 40.0                 # between the two macros of a bank
BAND_GAP = 20.0                  # between a bank 1 row and its link RAM
HALO_X = 20.0
HALO_Y = 5.0
CHANNEL_DENSITY = 0.5            # partial blockage over a RAM channel
MOUTH_LENGTH = 30.0              # soft blockage at each end of a RAM channel

# Planned orientation of each macro: (kind, port, bank) -> orientation.
ORIENTATION = {
    ("payload", 0, 0): "R0",
    ("payload", 0, 1): "MX",
    ("payload", 1, 0): "MX",
    ("payload", 1, 1): "R0",
    ("link", 0, None): "R0",
    ("link", 1, None): "MX",
}

# TRACKS
TRACK_X_PITCH = 0.48
TRACK_Y_PITCH = 0.42
TRACK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# PINS
PIN_LAYER_SIDES = {"west": "Metal3", "east": "Metal3", "north": "Metal2"}
PIN_LAYERS_ALLOWED = ["Metal2", "Metal3", "Metal4", "Metal5"]
TOP_ROUTING_LAYER = "TopMetal1"

# SCAN
SCAN_CHAINS = 8
FABRIC_CHAIN = 7                 # the one chain of fabric_clk registers
CLOCK_PORTS = ["core_clk", "fabric_clk"]
