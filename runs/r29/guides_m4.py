"""Counts Metal4 global-route guides by routing cell of 7.2 um (run r29's record).

Usage: python3 guides_m4.py ROUTE.GUIDE ...
Each guide box on Metal4 adds 1 to every routing cell that it covers, 2 for a clock net
(clknet*, twice width and spacing); clock nets are also counted by net. Prints the cells of
highest demand and of most clock nets. A diagnostic for the record, not a check.
"""
import sys,collections
def load(path):
    dem=collections.Counter(); clk=collections.Counter(); net=None
    for line in open(path):
        t=line.split()
        if len(t)==1 and t[0] not in '()': net=t[0]; continue
        if len(t)==5 and t[4]=='Metal4':
            x0,y0,x1,y1=[int(v) for v in t[:4]]
            g=7200
            for gx in range(x0//g,(x1-1)//g+1):
                for gy in range(y0//g,(y1-1)//g+1):
                    w=2 if net.startswith('clknet') else 1
                    dem[(gx,gy)]+=w
                    if net.startswith('clknet'): clk[(gx,gy)]+=1
    return dem,clk
for p in sys.argv[1:]:
    dem,clk=load(p)
    strip=[(k,v) for k,v in dem.items() if k[1]*7.2>2094]
    print(p, 'gcells with M4 guides',len(dem),'in strip',len(strip))
    print(' top demand', sorted(dem.items(),key=lambda kv:-kv[1])[:8])
    cc=sorted(clk.items(),key=lambda kv:-kv[1])[:8]
    print(' top clock guides', [((k[0]*7.2,k[1]*7.2),v) for k,v in cc])
    print(' gcells with >=3 clock nets on M4', sum(1 for v in clk.values() if v>=3), ' >=4', sum(1 for v in clk.values() if v>=4))
