# expect: spare_c04_nand0 output Y drives net spare_c04_low1
# level: book
/^    - spare_c04_low1 /s/ ( spare_c04_tie1 L )/& ( spare_c04_nand0 Y )/
