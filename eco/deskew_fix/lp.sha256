a0b2bb2160e7fe4789cc50585764c9f0702e2296e8083cc5ab56c13515764f21  6_final.def
