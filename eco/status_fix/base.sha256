0d64b3e01fcac33a09cdbd969337c3c4706eb6c7b0b848b1fdee2894033a733d  6_final.def
