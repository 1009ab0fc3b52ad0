# move the first vdd feed point by one strap pitch
0,/"TopMetal1", 34.260, 37.800/s//"TopMetal1", 34.260, 113.400/
