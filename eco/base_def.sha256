86c1ac1ffff8b0fb473b496015354dbef9d1a5afa95fcd2dd2ca6e25f14fea3c  build/pfit/final/pfit.def
