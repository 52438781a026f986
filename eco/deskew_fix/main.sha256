078d40a7d0af39f2547b6f47a711b9a7ace346c73a6ba8e6ee640605116ed84e  6_final.def
