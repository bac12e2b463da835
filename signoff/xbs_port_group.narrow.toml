# the narrow revision places the same partition layout; only the top changes
[files]
def = "build/xbs_port_group/final.def"
gds = "build/xbs_port_group/final.gds"
