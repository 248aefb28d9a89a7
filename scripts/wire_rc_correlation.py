"""Routed wire parasitics per um, for the flow's wire estimates (flow/layer_rc.tcl)

Usage: python3 scripts/wire_rc_correlation.py FINAL.def EXTRACTED.spef

Sets each net's extracted capacitance (coupling counted as load) and the sum of its
resistors against its routed length in the DEF, for signal and clock nets over 50 um.
"""
import re
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__)
deff, spef = sys.argv[1:]
# routed length per net and per layer
lengths={}
cur=None; innets=False
pt=re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
layer_re=re.compile(r'(?:ROUTED|NEW)\s+(Metal\d|TopMetal\d)')
with open(deff) as f:
    for line in f:
        if not innets:
            if line.startswith('NETS'): innets=True
            continue
        if line.startswith('END NETS'): break
        s=line.strip()
        if s.startswith('- '):
            cur=s.split()[1]; lengths[cur]=[0.0,0,0]
            continue
        m=layer_re.search(s)
        if m and cur:
            pts=pt.findall(s)
            if len(pts)>=2:
                x0,y0=pts[0]; x1,y1=pts[1]
                x1=x0 if x1=='*' else x1; y1=y0 if y1=='*' else y1
                d=abs(float(x1)-float(x0))+abs(float(y1)-float(y0))
                lengths[cur][0]+=d/2000.0
            if 'USE CLOCK' in s: lengths[cur][1]=1
        if 'USE CLOCK' in s and cur: lengths[cur][1]=1
# spef name map and caps
names={}; caps={}; npins={}
with open(spef) as f:
    mode=None
    for line in f:
        if line.startswith('*NAME_MAP'): mode='map'; continue
        if mode=='map':
            if line.startswith('*') and ' ' in line and line[1].isdigit():
                k,v=line.split(None,1); names[k]=v.strip(); continue
            elif line.strip()=='' : continue
            else: mode=None
        if line.startswith('*D_NET'):
            p=line.split(); n=names.get(p[1],p[1]); caps[n]=float(p[2])
tot_l=0; tot_c=0; rows=[]
for n,c in caps.items():
    key=n.replace('\\','')
    l=lengths.get(n) or lengths.get(key)
    if l is None:
        continue
    if l[0]<50: continue
    rows.append((l[0],c,l[1]))
print('%d extracted nets, %d routed nets, %d signal and clock nets over 50 um' % (len(caps), len(lengths), len(rows)))
if not rows:
    sys.exit('no nets matched between the DEF and the SPEF')
sig=[r for r in rows if not r[2]]
L=sum(r[0] for r in sig); C=sum(r[1] for r in sig)
print('signal nets >50um: total length %.0f um, cap %.1f pF, %.3f fF/um (includes pin caps)'%(L,C,1000*C/L))
for lo,hi in [(50,200),(200,500),(500,1000),(1000,5000)]:
    s=[r for r in sig if lo<=r[0]<hi]
    if s: print(lo,hi,len(s),'%.3f fF/um'%(1000*sum(r[1] for r in s)/sum(r[0] for r in s)))
# resistance per um
res={}
with open(spef) as f:
    cur=None; inres=False
    for line in f:
        if line.startswith('*D_NET'):
            cur=names.get(line.split()[1]); res[cur]=0.0; inres=False; continue
        if line.startswith('*RES'): inres=True; continue
        if line.startswith('*END'): inres=False; continue
        if inres:
            p=line.split()
            if len(p)==4: res[cur]+=float(p[3])
R=0; L2=0
for n,r in res.items():
    l=lengths.get(n)
    if l and l[0]>=50 and not l[1]:
        R+=r; L2+=l[0]
print('resistance %.5f kohm/um'%(R/L2/1000))
clk=[(lengths[n][0],caps[n],res.get(n,0)) for n in caps if n in lengths and lengths[n][1] and lengths[n][0]>=50]
if clk:
    print('clock nets', len(clk), '%.3f fF/um'%(1000*sum(c for _,c,_ in clk)/sum(l for l,_,_ in clk)), '%.5f kohm/um'%(sum(r for *_,r in clk)/sum(l for l,_,_ in clk)/1000))
