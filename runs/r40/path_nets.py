"""Estimated against extracted capacitance of each net on one path, for run R40.

Usage: python3 runs/r40/path_nets.py ESTIMATED_SPEF EXTRACTED_SPEF "PATH"
ESTIMATED_SPEF is build/checks/rc/estimated.spef of the rc_correlation check, EXTRACTED_SPEF the
base flow's 6_final.spef, PATH one line of build/checks/rc/paths.txt (its pins). Prints the
total capacitance (pF) of every net that a pin of the path is on, in path order."""
import sys

pins=sys.argv[3].split()
def parse(f):
    names={}; nets={}; cur=None; conn=False
    for l in open(f):
        if l.startswith('*') and len(l)>1 and l[1].isdigit() and cur is None and ' ' in l and not l.startswith('*D_NET'):
            k,v=l.split(None,1); names[k]=v.strip()
        if l.startswith('*D_NET'):
            w=l.split(); cur=names.get(w[1],w[1]); nets[cur]=[float(w[2]),[]]
        elif l.startswith('*CONN'): conn=True
        elif l.startswith('*CAP') or l.startswith('*RES'): conn=False
        elif l.startswith('*END'): cur=None; conn=False
        elif conn and cur and (l.startswith('*I') or l.startswith('*P')):
            w=l.split(); p=w[1]
            if ':' in p:
                a,b=p.rsplit(':',1); a=names.get(a,a); p=a+'/'+b
            else: p=names.get(p,p)
            nets[cur][1].append(p.replace('\\',''))
    return nets
e=parse(sys.argv[1]); r=parse(sys.argv[2])
pin2net={}
for n,(c,ps) in r.items():
    for p in ps: pin2net[p]=n
seen=[]
for p in pins:
    n=pin2net.get(p.strip('{}'))
    if n and n not in seen: seen.append(n)
for n in seen:
    print(f"{n:40s} est {e[n][0] if n in e else float('nan'):8.3f} ext {r[n][0]:8.3f} ratio {e.get(n,[float('nan')])[0]/r[n][0]:.3f} fanout {len(r[n][1])}")
