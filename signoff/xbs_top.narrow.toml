[files]
def = "build/xbs_top/narrow/final.def"
gds = "build/xbs_top/narrow/final.gds"
