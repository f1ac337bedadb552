# The grade's cells fill the free area of the fixed outline at about 69% on average, above the
# array region's limit, so its array region is not thinned (floorplan item open for the grade).
set array_reserve 0

