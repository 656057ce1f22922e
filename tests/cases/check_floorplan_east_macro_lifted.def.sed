# expect: east macro is not flush with the south and east edges
/fakeram_256x128 + FIXED ( [1-9][0-9]* [0-9]* ) N ;/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 1350 )/
