d1cddf05ccd657f3aa8de88cffd0f3a0c4f07c1f1ee6f34ab84c1dd94094eca2  6_final.def
