# Plant a 25 mV drop on one top VSS pin
s/^\(FILLER_0_100,VSS,M1,[0-9.]*,[0-9.]*,\)[0-9.]*$/\10.025000/
