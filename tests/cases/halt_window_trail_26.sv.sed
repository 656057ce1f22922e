# expect: result differs from the model
# run: +test=settings
# file: tb/book_tb.sv
s/HALT_TRAIL_940 = 13;/HALT_TRAIL_940 = 26;/
s/HALT_TRAIL_870 = 13;/HALT_TRAIL_870 = 26;/
