[files]
def = "build/xbs_port_group/final.def"
gds = "build/xbs_port_group/final.gds"
