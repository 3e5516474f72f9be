a7a945894ea1cd7d1dd78d4051a13d201ced48678e2deaafd847946308e7ee6d  pam.def
