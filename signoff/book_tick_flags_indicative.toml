[[allow]]
what = "unread_input"
names = ["tick_data[32]", "tick_data[33]", "tick_data[34]", "tick_data[35]", "tick_data[36]", "tick_data[37]", "tick_data[38]", "tick_data[39]", "tick_data[40]", "tick_data[41]", "tick_data[42]", "tick_data[43]", "tick_data[44]", "tick_data[45]", "tick_data[46]", "tick_data[47]", "tick_data[48]", "tick_data[49]", "tick_data[50]", "tick_data[51]", "tick_data[52]", "tick_data[53]", "tick_data[54]", "tick_data[55]", "tick_data[57]", "tick_data[58]", "tick_data[59]", "tick_data[60]", "tick_data[61]", "tick_data[62]", "tick_data[63]"]
reason = "the book keeps the low 8 bits of the tick's sequence number, which is all that a result beat has room for, and reads only flag bit 0, tick_data[56], which marks an indicative tick"
