46f7374362adf2ac12b961cd127e520432f77c5e7e486357c06ae47789f816b6  6_final.def
