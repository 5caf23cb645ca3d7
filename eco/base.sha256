49b438b0c8a7261205b154a7b612c7b4cae987e12fbf125605f2057b68d35e52  final.def
a411a6e7f59c939bb07d9e2b87a577a1e3e266f714244d966bb653f02a5050fe  final.def COMPONENTS
