# expect: result differs from the model
# run: +test=settings
# file: tb/book_tb.sv
s/HALT_LEAD_940 = 298,/HALT_LEAD_940 = 330,/
s/HALT_LEAD_870 = 301,/HALT_LEAD_870 = 333,/
