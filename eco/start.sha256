d7ee56375719fa91581b85d5cf9b03a731069911da7aed53bdffd1a01dc1a526  synth/eqic.v
e0116116fbdb54584948341e35bb246646f92651040a9fbef3fdad74c6944fb3  results/ihp-sg13g2/eqic/eco/6_final.v
a2dd61822e22756414a0a6a8a67e70f915f5264e29168cbddc4903dc1e488910  results/ihp-sg13g2/eqic/eco/6_final.def
4599d7bf630720f3dcdf709e1db33b7c207dc1d2b44c73465117f2a5c2276715  6_final.gds  (8895078 records)
