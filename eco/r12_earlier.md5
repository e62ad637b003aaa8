510f857a42f9cda8418e169634152aa5  build/tile/final/puw_tile.def
41e25cda4cea489784b6a8183737fc74  build/top/final/puw_top.def
d36feda70738d433bbcec9a001dc6450  build/eco1/tile/final/puw_tile.def
41e25cda4cea489784b6a8183737fc74  build/eco1/top/final/puw_top.def
