08b888a02d705932843ddcc53fd8152c5569e1825ec5336928d64789ea91c70a  final.def
deb89cd096e52be27b0e8a89faba888fb0b9b5e662ff81481eefe6a4a7691993  views/fct_slice.lef
8f79dfe38fcbc5124103eee4dee0d9d6cccce5be2dd96924f74623a38806d9e4  views/fct_slice_slow.lib
eebf3edf6ab0bb20676576c7fd0deb01e1e008d3a103dc073a28585930bbcf8a  views/fct_slice_typ.lib
43677d265d20fb3b132dabda29a3f23720a54dfc9354aab69591da42efa89514  views/fct_slice_fast.lib
0801e322ae99cdf779fe2384c35e148d758e5843fd340676d964b9840a7500fe  final.gds (time stamps cleared)
