08b888a02d705932843ddcc53fd8152c5569e1825ec5336928d64789ea91c70a  fct_slice.def
776fca5e3dcc6b966f132909cfacbaa7389046d3550ad8089697163cd5bae390  fct_slice.func.ff.sdc
830b3af8a94b2975a13047e3a12132fc7fc93f2282fd0994d680d223a946493b  fct_slice.func.ss.sdc
f6334982e8716ab37e0efb403b4df6edc608008feb708b44b007cf06206a20a7  fct_slice.func.tt.sdc
0801e322ae99cdf779fe2384c35e148d758e5843fd340676d964b9840a7500fe  fct_slice.gds (time stamps cleared)
deb89cd096e52be27b0e8a89faba888fb0b9b5e662ff81481eefe6a4a7691993  fct_slice.lef
6c3d6f785cddf2bfb96963eb9ba9dd3a4e5cae51f1369e10e5ab37377f05a7a1  fct_slice.shift.ff.sdc
edd63899d0d134aa299d465da9b8b37d4d893b071b6f88829c20b152f4dc90db  fct_slice.shift.ss.sdc
23f4d85c9edb5c0c0df034eba7510b2b154f198cf46b81db85ffcaf70220a8f4  fct_slice.shift.tt.sdc
af100c387439cd57cfd7965d190f2a1b6d919d165ca5d2e807b619906b23e582  fct_slice.spef (without its date)
392cb25e17e81c5737866c99eaa0a0a66e655b08b4ba0668e8501250c46f3175  fct_slice.v
43677d265d20fb3b132dabda29a3f23720a54dfc9354aab69591da42efa89514  fct_slice_fast.lib
8f79dfe38fcbc5124103eee4dee0d9d6cccce5be2dd96924f74623a38806d9e4  fct_slice_slow.lib
eebf3edf6ab0bb20676576c7fd0deb01e1e008d3a103dc073a28585930bbcf8a  fct_slice_typ.lib
