# expect: west macro is R0, not MY
/fakeram_256x128 + FIXED ( 0 [0-9]* ) FN ;/s/ FN ;$/ N ;/
