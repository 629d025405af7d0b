2eeb397bce1758f3daa846a00b36546780e7c998037006b62ed17b1e16d98b9b  6_final.def
