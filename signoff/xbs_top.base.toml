[files]
def = "build/xbs_top/final.def"
gds = "build/xbs_top/final.gds"
