510f857a42f9cda8418e169634152aa5  build/tile/final/puw_tile.def
41e25cda4cea489784b6a8183737fc74  build/top/final/puw_top.def
d36feda70738d433bbcec9a001dc6450  build/eco1/tile/final/puw_tile.def
41e25cda4cea489784b6a8183737fc74  build/eco1/top/final/puw_top.def
a18be260e12c935668931e211f87bdd6  build/r12/tile/final/puw_tile.def
a4c7d6cfc73338e759134e724e1a849d  build/r12/top/final/puw_top.def
d9d57551d201fab277352ce7fbc88f13  build/r13/tile/final/puw_tile.def
200549ef642a0615ca1c84340d725f02  build/r13/top/final/puw_top.def
5a1393679f2c53c7a81eba8a723dfa5c  build/r14/tile/final/puw_tile.def
04f7af6afd097ef93e037335d4a29c7d  build/r14/top/final/puw_top.def
edf3211c619660854cd9a33e3ecf4d8a  build/r15/tile/final/puw_tile.def
323cd85479a0b82fd00b3e8999533ef8  build/r15/top/final/puw_top.def
