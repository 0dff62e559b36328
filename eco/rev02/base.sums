# Release 1.1 (commit 5e2e093, layout route10): the final DEF, and the GDS with its stream dates cleared
def ac02d534f6559bd79c43acf83290376dc01f75b91a0c6e93678cae9bc618e1c6
gds 26368f094af997467cd4db1ab0a85645967078cd949c07b1483f50d649b829dd
