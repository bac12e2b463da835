[files]
def = "build/xbs_port_group/narrow/final.def"
gds = "build/xbs_port_group/narrow/final.gds"
