e1b95840a7160576a8ade07c71e8fd805737c37afebd215f60bda46b84ac81d2  6_final.def
