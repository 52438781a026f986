5252c9a944464d5f37e7afc9f3f43d6225b3abc5fa0c4ac7aaffc030aa952126  6_final.def
