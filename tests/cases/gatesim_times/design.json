{"bench": {"plusargs": ["+test=a", "+test=b +seed=2"]}}
