# expect: result differs from the model
# run: +test=settings
# file: tb/book_tb.sv
s/HALT_LEAD = 298, HALT_TRAIL = 17/HALT_LEAD = 330, HALT_TRAIL = 17/
